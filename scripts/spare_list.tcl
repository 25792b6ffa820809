source flow/common.tcl
source flow/backend.tcl
read_db $::env(ODB)

# SPARES
# Every spare's master, name, module and place, for the next metal-only fix.
check_spares final
file copy -force $report_dir/final_spares.txt $report_dir/spares_final.txt
file delete $report_dir/final_spares.txt

# DECAP
set file [open $report_dir/route_summary.txt]
set routed ""
foreach line [split [read $file] "\n"] {
  regexp {^decap cells (\d+) } $line -> routed
}
close $file
if {$routed eq ""} {
  error "no decap count in route_summary.txt"
}
set final [decap_count]
puts "decap cells: route stage $routed, final $final"
if {$final != $routed} {
  error "decap cells: $final in the final database against $routed at the route stage"
}
