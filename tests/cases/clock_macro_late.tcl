# Macro with its write clock behind an extra buffer

# Find the write clock gate of the first bucket macro
set gate [[ord::get_db_block] findInst u_meter.u_bucket_ram0.u_wclk_gate.u_icg]
if {$gate eq "NULL"} { error "case: no write clock gate on u_meter.u_bucket_ram0" }
set net [[$gate findITerm GCLK] getNet]

# Put a buffer between the gate and the macro, which delays only the write clock
puts "case: [$net getName] delayed by a BUFx6f"
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name case_buffer -net_name case_net
