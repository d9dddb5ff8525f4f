read_verilog -lib -overwrite flow/cells_bb_extra.v
hierarchy -check
setattr -mod -set keep_hierarchy 1 *_copy *_copy$*
proc

# Each module is optimised once before flatten too, so a flip-flop that opt_dff slices keeps the instance
# name that flatten puts in front of it
opt_clean
opt

# As in synthesis, every unit but the triplicated copies is flattened and constants are propagated, so a
# flip-flop that synthesis removes is not listed
flatten
opt_clean
opt
memory_collect
