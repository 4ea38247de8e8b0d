# Take step only on a finished slot
s/take_step = window_end < drain_slot || (clear_current/take_step = (clear_current/
