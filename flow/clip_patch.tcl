yosys -import

set out $::env(CLIP_PATCH_DIR)
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libs -liberty {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_*.lib.gz]
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

read_verilog -sv $::env(TURMERIC_HOME)/eco/clip_patch.v
synth -flatten -top clip_patch
abc -D 1000 {*}$libs {*}$dont_use
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
tee -o $out/clip_patch_stat.txt stat {*}$libs
write_json $out/clip_patch.json
write_verilog -noattr $out/clip_patch.v
