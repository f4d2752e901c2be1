# Buffers from placement and repair join the supply nets here, since the
# grid's connection rules only reach cells that existed when pdngen ran.
global_connect
