# Multicast scheduler reads of empty heads
# formal/prove.sh reads the gold and gate of formal/fls_mc_scheduler_reads.sv
# first. The skip list names the nets that carry the fields of empty heads,
# which may differ, so they are left unmatched. Each other net is proved from
# the matched nets that feed it, and a register from their values one step
# earlier. Every register loads in every step of that proof, so the result holds
# whichever slot clocks tick.
proc
opt_expr -mux_undef
opt_clean
equiv_make -blacklist formal/fls_mc_scheduler_reads.skip fls_mc_scheduler_gold fls_mc_scheduler_gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
