# Drain step without the advance
s/clear_current ? drain_slot + 10'd1 : drain_slot;/clear_current ? drain_slot : drain_slot;/
