# Supply connection of new cells

# Connect the buffers that placement and repair added, because ORFS leaves
# their supply pins open until routing
global_connect
