yosys -import

set out $::env(ACC_SLOT_DIR)
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libs -liberty {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_*.lib.gz]
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

read_verilog -sv $::env(TURMERIC_HOME)/flow/acc_slot_patch.v
synth -flatten -top acc_slot_patch
abc -D 1000 {*}$libs {*}$dont_use
opt_clean -purge
tee -o $out/acc_slot_stat.txt stat {*}$libs
write_verilog -noattr $out/acc_slot_patch.v
