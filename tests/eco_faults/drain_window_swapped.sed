# Drain window choices swapped
s/take_step ? drain_step : window_end;/take_step ? window_end : drain_step;/
