# The stock floorplan stage repairs timing without reading DONT_USE_CELLS,
# so it would size into the xp cells and DFFHQx4. The list is applied here
# first.
set_dont_use $::env(DONT_USE_CELLS)
