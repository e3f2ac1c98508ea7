# ============================================================================
# synth.tcl
# gatesyn synthesis of one level at SS
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The list comes from tools.mk in order: the first file sets the units.
read_liberty {*}$::env(SYNTH_LIBS)

# Only the QN flops stay, because the layout swaps every register for SDFHx1,
# which has QN alone and no reset. Scan flops come from that swap, and clock
# gates only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their RTL names and are never merged, because the top
# replicates its launch registers on purpose and the sign-off pairs by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# estimate of the tree's depth must not reach the port paths. A latency of 0
# on every clock ends that estimate.
set_clock_latency 0 [all_clocks]

# Layout loses more than the sign-off derate allows for, and synthesis keeps
# no margin of its own, so cells are built against 10% late here.
set_timing_derate -late -cell_delay 1.10

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The hardest rewrites are left out, because with them the proof of the top
# against its RTL stayed open after 12 minutes. That costs no period here.
synthesize -effort high -provable -stages $out_dir/stages

write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cell_usage.txt
report_checks -path_count 20    > $out_dir/timing.txt
report_estimate -path_count 4   > $out_dir/estimate.txt

set cells       0
set buffers     0
set flops       0
set slvt        0
set macros      0
set area        0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro] || $cell_area eq ""} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# The worst slack is taken from the estimate, which counts wires and the
# buffers that layout will add. report_checks leaves wide nets unbuffered
# and reads hundreds of ps worse.
set estimated_slack ""
set estimate [open $out_dir/estimate.txt]
foreach line [split [read $estimate] \n] {
    if {[regexp {, slack (-?[0-9.]+)$} $line -> slack]} {
        if {$estimated_slack eq "" || $slack < $estimated_slack} {
            set estimated_slack $slack
        }
    }
}
close $estimate
if {$estimated_slack eq ""} {
    error "no timed path in $out_dir/estimate.txt"
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-20s %s"   design             $top]
puts $summary [format "%-20s %d"   cells              $cells]
puts $summary [format "%-20s %d"   cells_no_buffers   [expr {$cells - $buffers}]]
puts $summary [format "%-20s %d"   flops              $flops]
puts $summary [format "%-20s %d"   macros             $macros]
puts $summary [format "%-20s %.1f" cell_area_um2      $area]
puts $summary [format "%-20s %.2f" slvt_pct           [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $summary [format "%-20s %s"   estimated_slack_ps $estimated_slack]
close $summary
