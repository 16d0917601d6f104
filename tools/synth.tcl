# Usage: gatesyn tools/synth.tcl SOURCES.tcl OUT_DIR
# SOURCES.tcl sets top, rtl_files, include_dirs, defines, parameters and target_ps (written from design.json by tools.mk).
lassign $argv sources_file out_dir
source $sources_file
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# Slow corner. LVT is the base flavour and comes first, so it also gives the units.
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef [list $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef]

# CELLS
# The one list of flow/dont_use.cells (exported by flow.mk): the platform's weak drives, scan flops and
# clock gates (placed later or by hand), and flops without a scan twin of the same output polarity.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers stay one to one with the RTL and store its polarity, for the equivalence and register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# PERIOD
# A clock that one path misses by far relaxes every other path to that miss (FLOW-042), which left
# the lanes and expand with ripple carries of FAx1 and MAJx2. With the period free and a steep
# price on time (-tradeoff 3), each path is built as fast as it pays, and no faster than the
# target; the layout's repair closes the rest.
set_free_period -least $target_ps

# RTL
set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }
foreach define $defines { lappend read_options -define $define }
if {[info exists parameters]} {
    foreach parameter $parameters { lappend read_options -parameter $parameter }
}
read_rtl -top $top {*}$read_options {*}$rtl_files
link_design

# Every instantiated clock gate stays, also one whose enable is tied high.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $sdc_file

# After the clock tree the port budgets count from the registers' mean clock arrival (reference pin),
# so synthesis times ports against the registers' edge and leaves the tree to layout.
set_clock_latency 0 [get_clocks clk]

# The inner stages guide the equivalence proof and do not change the netlist.
synthesize -tradeoff 3 -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
