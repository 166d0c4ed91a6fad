source flow/timing.tcl

# the constraints as applied, with the reference pins that the budgets picked
write_sdc -digits 6 $out/applied_${mode}_$corner.sdc

set figures [open $out/flow_${mode}_$corner.tsv w]
puts $figures "setup\t[format %.4f [worst_slack -max]]"
puts $figures "hold\t[format %.4f [worst_slack -min]]"
close $figures
