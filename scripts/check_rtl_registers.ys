setattr -unset init
hierarchy -top lifou_sg
proc
flatten
opt_clean

# the memory mapping of flow/synth_keep.tcl, so that each array word is a register of its own name
memory -nomap -nordff
memory_map
opt_clean

techmap
opt_clean
dfflegalize -cell $_DFF_P_ 01
opt_clean
delete t:$scopeinfo
