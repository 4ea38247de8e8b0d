# Drain position from the window end
s/drain_slot <= drain_window;/drain_slot <= window_end;/
