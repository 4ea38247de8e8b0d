# Take step only below the position
s/ || (clear_current && window_end == drain_slot);/;/
