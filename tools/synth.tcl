# ============================================================================
# synth.tcl    Synthesis to ASAP7 LVT cells with gatesyn
# ============================================================================

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF), so the SRAM views, in ns and pF,
# come last.
foreach file $::env(SYNTH_LIB_FILES) {
  read_liberty $file
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ============================================================================
# Registers and clock gates
# ============================================================================

# Registers keep their names, their polarity and their count, so that scan,
# the equivalence proof and sign-off's register match see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Each unit is kept, so that every cell's name begins with its unit.
set_keep_hierarchy -all -min_size 200

# ============================================================================
# Synthesis
# ============================================================================

set includes {}
foreach folder $::env(RTL_INCLUDE) {
  lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The ICG cells of the clock_gate wrapper stay as written.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/$top.v
