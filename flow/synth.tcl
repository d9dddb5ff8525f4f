yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set cells_bb $::env(ECP5_CELLS_BB)

set files {}
set list [open rtl/files.f r]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend files $line }
}
close $list

# ELABORATION
# Yosys's cell library has no SEDGA, so flow/cells_bb_extra.v declares it. It is read a second time by
# read_verilog because the black box that read_slang leaves has no parameters, which synth_ecp5 rejects.
read_slang --keep-hierarchy -v $cells_bb -v flow/cells_bb_extra.v {*}$files --top $top -G SED_BLOCK=$::env(SED_BLOCK) \
  -G PRIORITY_CLASS=$::env(PRIORITY_CLASS)
read_verilog -lib -overwrite flow/cells_bb_extra.v
hierarchy -check -top $top

# TRIPLICATED COPIES
# Every copy module keeps its own hierarchy, so no optimisation merges logic across the three copies.
setattr -mod -set keep_hierarchy 1 *_copy *_copy$*
tee -o $build/synth/copies.txt select -list-mod *_copy *_copy$*

# SYNTHESIS
synth_ecp5 -top $top -nowidelut -nodsp -abc9 -json $build/synth/$top.json
tee -o $build/synth/utilisation.txt stat
write_verilog -noattr $build/synth/${top}_syn.v
