# Supply connections

# Connect the cells that placement and repair have added, since the flow
# otherwise leaves their supply pins open until the final report
global_connect
