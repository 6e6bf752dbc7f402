# Worst slack of a saved layout on extracted wires, with the timer's list of
# unclocked registers
source flow/settings.tcl
source flow/settings_route.tcl
read_db $::env(SLACK_LAYOUT)
source flow/libraries.tcl
source flow/timing.tcl
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(SLACK_LAYOUT)]_slack.spef
write_spef $spef
read_spef $spef
file delete $spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_setup -verbose
