# Setup repair at placement
# Sizing and Vt swaps after repair_design, so that the placed slack reflects
# what the cells can do and not only what synthesis mapped.
repair_timing_helper -setup -skip_last_gasp
