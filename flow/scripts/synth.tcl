# Synthesis

set top fonyod_mep
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Cells the mapper must leave alone. The clock gate enters only where the RTL
# instantiates it, and scan flops come later from scan_replace.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Map for delay at the clk period
set period_ps 7500

# Read the design
yosys read_liberty -lib $cell_lib
yosys read_liberty -lib $sram_lib
foreach file $::env(RTL_FILES) {
  yosys read_verilog -defer $file
}
yosys hierarchy -check -top $top

# Elaborate and flatten, with Booth multipliers
yosys synth -top $top -flatten -booth -run :fine

# Map adders as parallel-prefix trees, because ripple carries miss the clock
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map +/choices/han-carlson.v
yosys opt -fast
yosys synth -top $top -run check:
yosys opt -purge

# Name every flop after the register it holds
yosys splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt
yosys setundef -zero
# Map the pclk domain and the reset bypass muxes in a run of their own, so that a change in the
# register file does not remap the clk logic. In one run with it, the register file's new
# delivery logic alone took the placed clk setup from -0.15 to -1.21 ns.
yosys select -set reset_muxes w:clk_rst_n w:pclk_rst_n %ci1 {t:$_MUX_} %i
yosys select -assert-count 2 @reset_muxes
yosys select -set pclk_logic a:src=*apb_regs.v* a:src=*settings_sender.v* a:src=*status_receiver.v* @reset_muxes
yosys select -assert-min 100 @pclk_logic
yosys abc -liberty $cell_lib -D $period_ps {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -p" * @pclk_logic %d
yosys abc -liberty $cell_lib -D $period_ps {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" @pclk_logic

# Clean up and tie constants
yosys splitnets
yosys opt_clean -purge
yosys hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys check -assert -mapped

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
yosys tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib

# Count cells without buffers and ties
set cells 0
set macros 0
set buffers 0
set ties 0
set stat [open $reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count cell] &&
      ![regexp {^\s+(\d+)\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count cell]} {
    continue
  }
  if {[string match RM_* $cell]} {
    incr macros $count
  } elseif {[string match sg13g2_buf_* $cell]} {
    incr buffers $count
  } elseif {[string match sg13g2_tie* $cell]} {
    incr ties $count
  } else {
    incr cells $count
  }
}
close $stat

# Report the count
set report [open $reports/synth_cells.txt w]
puts $report "logic_cells $cells"
puts $report "macros $macros"
puts $report "buffers $buffers"
puts $report "ties $ties"
close $report
puts "synth: $cells cells and $macros SRAMs, without $buffers buffers and $ties ties"
