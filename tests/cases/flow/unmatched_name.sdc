# Lane constraints with a port name that matches nothing
source constraints/tqm_lane.func.sdc
# Deliberately names a port the lane does not have.
set_false_path -to [get_ports rsp_valid_late]
