# Synthesis of one level at the slow corner, driven by tools/synth.mk

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
# Macro views come last because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef -library $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Sources
foreach box [env_list SYNTH_BLACKBOXES] {
    read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)

# Design rules
# Registers keep their names, polarity and count, so that the sign-off
# register trace and the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [env_list SYNTH_RESETS]
set_tie_cells -per_port

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Kit cells of the RTL
# A clock gate whose enable is tied high would become a wire otherwise.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -format end > $out/ends.txt
write_register_record -flat $out/registers.tsv

# Netlist and equivalence reference
write_netlist $out/$top.v
write_reference -findings $out/reference.found $out/reference.v
