# SLACK ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [sta::worst_slack -max]], tns [format %.3f [sta::total_negative_slack -max]],\
 hold [format %.3f [sta::worst_slack -min]], ths [format %.3f [sta::total_negative_slack -min]]"
report_design_area
