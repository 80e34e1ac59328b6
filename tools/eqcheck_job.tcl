# eqcheck job, a netlist against the RTL

# Read the arguments
# -clock_gates as_enables lets each library clock gate of the netlist stand
# for an enable of what it clocks, for a reference whose clocks are not gated.
set clock_gates ""
if {[lindex $argv 0] eq "-clock_gates"} {
  set clock_gates [lindex $argv 1]
  set argv [lrange $argv 2 end]
  if {$clock_gates ni {as_cells as_enables}} {
    puts stderr "eqcheck_job: -clock_gates takes as_cells or as_enables, not '$clock_gates'"
    exit 2
  }
}
set split [lsearch -exact $argv --]
if {[llength $argv] < 5 || $split < 4} {
  puts stderr "usage: tclsh tools/eqcheck_job.tcl ?-clock_gates as_cells|as_enables? NAME NETLIST HINTS LIBERTY.. -- RTL.."
  exit 2
}
lassign $argv name netlist hints
set libraries [lrange $argv 3 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set top gimlet_vd
set synth gatesyn
if {[info exists env(SYNTH)]} {
  set synth $env(SYNTH)
}
set eqcheck eqcheck
if {[info exists env(EQCHECK)]} {
  set eqcheck $env(EQCHECK)
}

# Outputs that the stitched scan chains drive and the RTL ties low
set removed {scan_out}

# Work in the real folder, because eqcheck refuses a path through a link
set work_dir build/eqcheck
if {[info exists env(EQCHECK_DIR)]} {
  set work_dir $env(EQCHECK_DIR)
}
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/$name
file mkdir $work/$name
puts "eqcheck_job: $name in $work"

# Write the reference without the scan outputs
set command [list {*}$synth ref --top $top -o $work/$name/ref.v --findings $work/$name/findings.txt]
foreach library $libraries {
  lappend command --lib $library
}
foreach port $removed {
  lappend command --remove-port $port
}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) {
    lappend command -D $define
  }
}
exec {*}$command {*}$sources >@stdout 2>@stderr
puts "eqcheck_job: reference written"

# Copy the netlist without the scan outputs
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)" $text -> header]} {
  puts stderr "eqcheck_job: no module $top in $netlist"
  exit 2
}
set ports {}
foreach port [split [string range $text {*}$header] ,] {
  set port [string trim $port]
  if {$port ni $removed} {
    lappend ports $port
  }
}
set text [string replace $text {*}$header [join $ports ", "]]
foreach port $removed {
  set pattern "\\moutput(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regsub -all $pattern $text "wire\\1 $port;" text] != 1} {
    puts stderr "eqcheck_job: no single output $port in $netlist"
    exit 2
  }
}
set channel [open $work/$name/net.v w]
puts -nonewline $channel $text
close $channel
puts "eqcheck_job: netlist copied without $removed"

# Copy the synthesis stages, which guide the search
set hint_list {}
if {$hints ne "-"} {
  file copy $hints $work/$name/hints
  set hint_list "'$name/hints'"
}

# Write the job
# Scan enable is held low, since scan is compared in functional mode only.
# Two clocks need control_rule off, which leaves glitches and crossings to
# the crossing check of sign-off.
set quoted [lmap library $libraries {string cat ' $library '}]
set channel [open $work/$name.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$name/ref.v', '$name/ref.v.boxes'\]"
puts $channel "  - \['$name/net.v', '$name/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[clk_det, clk_sys\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
if {$clock_gates ne ""} {
  puts $channel "clock_gates: $clock_gates"
}
puts $channel "hints: \[$hint_list\]"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: '$name.json'"
puts $channel "log_file: '$name.log'"
close $channel

# Run the proof from the real folder
cd $work
puts "eqcheck_job: proving $netlist"
set start [clock milliseconds]
set status [catch {exec {*}$eqcheck --config $name.yaml >@stdout 2>@stderr} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  set code 5
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    set code [lindex $error 2]
  }
}
set verdicts {0 equivalent 1 {not equivalent} 2 {no answer} 3 {netlist refused} 4 {job refused}}
set verdict "did not run"
if {[dict exists $verdicts $code]} {
  set verdict [dict get $verdicts $code]
}
puts "eqcheck_job: $name [format %.1f $seconds] s, exit $code, $verdict"
exit $code
