# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 cells
# -----------------------------------------------------------------------------

yosys -import

source flow/kit.tcl
source $::env(CONFIG)

set top     $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reports

# Only the flat string arrays of design.json are needed here.
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        error "design description has no \"$key\" list"
    }
    return [regexp -all -inline {[^",\s][^"]*} [regsub -all {"\s*,\s*"} $body "\" \""]]
}

# Sources
set handle [open $::env(DESIGN_JSON)]
set description [read $handle]
close $handle
set sources [json_strings $description files]
if {![llength $sources]} { error "no RTL files listed in $::env(DESIGN_JSON)" }
foreach source $sources {
    if {![file exists $source]} { error "RTL file $source is missing" }
}

# Libraries
set map_libs [kit_libs SS $synth_flavours]
set seq_lib  [lindex [kit_libs SS RVT] end]
foreach lib [concat $map_libs $kit_macro_libs] {
    read_liberty -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module [concat $kit_macros $synth_blackboxes] {
    lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# The front end hands generate indices to black-box instances as parameters, which a netlist reader
# refuses, so they are dropped.
foreach module $synth_blackboxes {
    set names [regexp -all -inline {parameter \\(\w+)} [tee -q -s result.string dump t:$module]]
    foreach {match name} $names {
        setparam -unset $name t:$module
    }
}

# Generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine:
opt -purge

# Adders
if {$synth_adders eq "kit"} {
    extract_fa
    techmap -map $kit_adder_map
    techmap
    opt -fast -purge
} elseif {$synth_adders ne "none"} {
    error "synth_adders is '$synth_adders', not kit or none"
}

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flops, RVT only
set dont_use {}
foreach pattern $kit_dont_use { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use
opt_clean

# Logic
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
abc {*}$lib_args {*}$dont_use -D $synth_period_ps -constr $constraints
opt_clean -purge

# Ties and clean-up
hilomap -singleton -hicell {*}$kit_tie_hi -locell {*}$kit_tie_lo
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat [kit_libs SS {RVT LVT SLVT}] $kit_macro_libs] { lappend stat_args -liberty $lib }
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $out_dir/reports/synth_check.txt check

# Threshold flavours
proc count_cells {selection} {
    set text [tee -q -s result.string select -count $selection]
    if {![regexp {(\d+) objects} $text -> count]} { error "cannot count $selection" }
    return $count
}
set flavours {}
set cells 0
foreach suffix {R L SL} {
    dict set flavours $suffix [count_cells t:*_ASAP7_75t_$suffix]
    incr cells [dict get $flavours $suffix]
}
set report [open $out_dir/reports/synth_vt.txt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {suffix label} {R RVT L LVT SL SLVT} {
    set count [dict get $flavours $suffix]
    puts $report [format "%-6s %8d %6.1f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts $report [format "%-6s %8d" total $cells]
close $report

# Netlist
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
