lassign $argv work netlist stages top
set rtl_files [lrange $argv 4 end]
file delete -force $work
file mkdir $work/in

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  rob $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  cal $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
foreach {name path} $libraries {
  read_liberty $path
  file copy $path $work/in/$name.lib
}

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains after stitching, so both sides lose them.
read_rtl -top $top {*}$rtl_files
set scan_outputs {scan_out}
remove_ports $scan_outputs
write_reference -findings $work/in/findings.txt $work/in/reference.v

# NETLIST
# A copy in which the scan outputs become plain wires.
set source [open $netlist]
set text [read $source]
close $source
regexp -indices {module\s+\S+\s*\([^;]*\);} $text header
set head [string range $text {*}$header]
foreach port $scan_outputs {
  regsub -all "\\s*,\\s*$port\\M" $head {} head
  regsub -all "\\m$port\\s*,\\s*" $head {} head
}
set text [string replace $text {*}$header $head]
foreach port $scan_outputs {
  regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?(\\s+$port\\s*;)" $text {\1wire\2\3} text
}
set copy [open $work/in/netlist.v w]
puts -nonewline $copy $text
close $copy

# GUIDES AND JOB
# The checker takes its inputs from one folder below the job.
file copy $stages $work/in/stages
file copy tools/eqcheck.yaml $work/job.yaml
