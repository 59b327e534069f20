# ==============================================================================
# connect.tcl    Supply pins of the cells that a step added
# ==============================================================================

# Placement and repair add buffers whose supply pins stay open until the rules
# of pdn.tcl, kept in the database, are applied again.
global_connect
