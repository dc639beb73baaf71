# Synthesis of notchback_ddt for IHP SG13G2
yosys -import
source flow/settings.tcl
set build $::env(FLOW_BUILD)

# Kit cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Units stay modules until they are counted, everything below them is flattened
select -set units $top/c:* %M
setattr -mod -set keep_hierarchy 1 @units
select -clear
foreach cell $keep_cells {
  setattr -set keep 1 */t:$cell
}

# Every RTL register stays a flop of its own name, so that the netlist can be compared with
# the RTL register by register. Arrays are mapped before they can be widened into one word,
# flops are split to bits before repeated bits fold (bist_din), and keep stops equal flops
# from merging (the banks' din_q).
synth -top $top -nofsm -run :coarse
yosys proc
memory_map
simplemap t:$*dff* t:$*dlatch*
setattr -set keep 1 {t:$_*DFF*} {t:$_DLATCH*}
synth -top $top -nofsm -run coarse:fine
flatten
opt_clean -purge

# Fine stage of synth with -keepdc, which keeps a flop whose input is constant (bit 14 of the
# phasor table's cosine)
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check

# Readable flop names for equivalence. splitnets adds the new wires in an order that changes
# from run to run: closing runs F and G, from the same RTL and script, got netlists with the same
# cell counts but their cells and nets in another order and under other names, and so two
# different layouts. sort puts every module's objects in name order after it; two syntheses
# then gave the same netlist.
splitnets
sort
yosys rename -wire t:*DFF*
opt -purge -keepdc

# Flops, then logic with ABC on the slow corner
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt -keepdc
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty [lindex $slow_libs 0] {*}$dont_use_args \
  -constr $build/abc.constr -D $clock_period_ps
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Per-unit counts need the hierarchy
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
write_json $build/1_synth_hier.json
exec python3 scripts/count_cells.py $build/1_synth_hier.json --top $top \
  --liberty {*}$slow_libs --output $build/cell_counts.txt
tee -q -o $build/synth_stat.txt stat {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $build/synth_stat_flat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
