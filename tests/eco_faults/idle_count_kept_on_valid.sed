# Idle count not restarted by rel_valid
s/if (rst | ~early_en | rel_valid) begin/if (rst | ~early_en) begin/
