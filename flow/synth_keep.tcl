# Flat synthesis merges equal registers (opt_merge), such as the bank address registers of the
# tiles of one way, which the front end reads as small memories. The memories are mapped to
# registers here and every register is kept, so that each register of the RTL stays in its tile
# under its own name. -nordff: a register that samples one word of such an array (the output
# register desc_out_valid <= valid[7], say) stays a register of its own. Merged into the array's
# read port, it came out of memory_map as two flops and an AND gate on the output.
memory -nomap -nordff
memory_map
opt_clean
setattr -set keep 1 {t:$*dff*} {t:$dffsr*} {t:$aldff*} {t:$*latch*}

# State registers keep their RTL encoding and names: the engine's state was recoded one-hot once
# the victim index left the engine, and lost its register names.
setattr -set fsm_encoding {"none"} w:*
