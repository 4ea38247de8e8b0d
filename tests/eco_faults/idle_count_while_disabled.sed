# Idle count runs with the bit clear
s/if (rst | ~early_en | rel_valid) begin/if (rst | rel_valid) begin/
