# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to scan-ready, clock-gated cells
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set out             $::env(FLOW_OUT)
set slow_lib        [lindex [dict get $corner_libs slow] 0]
set sram_slow_lib   [lindex [dict get $corner_libs slow] 1]
set dont_use_args   {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# ---------------------------------------------------------------------------
# Read and elaborate
# ---------------------------------------------------------------------------

read_liberty -lib -ignore_miss_dir $slow_lib
read_liberty -lib -ignore_miss_dir $sram_slow_lib
read_slang --top $design --ignore-assertions --threads $threads {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis, flat
# ---------------------------------------------------------------------------

synth -flatten -top $design -run :fine
synth -top $design -run fine:check -noabc
opt_clean -purge

# ---------------------------------------------------------------------------
# Clock gates from register enables
# ---------------------------------------------------------------------------

clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_flops
yosys cd $design
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    connect -port [file tail $gate] SCE $scan_enable
}
yosys cd

# ---------------------------------------------------------------------------
# Flops, keeping their register names
# ---------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Every flop becomes its scan twin with SCE on the scan enable
techmap -map flow/scan_map.v t:$flop_cell
yosys cd $design
foreach flop [tee -q -s result.string select -list t:$scan_flop_cell] {
    connect -port [file tail $flop] SCE $scan_enable
}
yosys cd

# ---------------------------------------------------------------------------
# Logic mapping for delay
# ---------------------------------------------------------------------------

setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script flow/abc.script -liberty $slow_lib {*}$dont_use_args -constr $out/abc.constr -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---------------------------------------------------------------------------
# Checks and netlist
# ---------------------------------------------------------------------------

tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $slow_lib -liberty $sram_slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
