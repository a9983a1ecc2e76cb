# A hand-off SDC that still loads the sign-off helper from the machine
/^# Count budgets from the mean clock arrival/a source /opt/signoff/sdc.tcl
