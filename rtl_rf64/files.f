# RTL of the 64-word register-file derivative: the low-power revision's, with 128 x 64 wrappers built from two halves
rtl_rf64/fakeregfile_64x64.v
rtl/twm_ahb.v
rtl/twm_cal_bound.v
rtl/twm_cal_free.v
rtl/twm_cal_queue.v
rtl/twm_cal_search.v
rtl/twm_calendar.v
rtl/twm_clock_gate.v
rtl/twm_event_counter.v
rtl/twm_ingress.v
rtl/twm_meter.v
rtl/twm_meter_refill.v
rtl/twm_meter_wait.v
rtl/twm_park.v
rtl/twm_passthru.v
rtl/twm_regs.v
rtl/twm_release.v
rtl/twm_reset_sync.v
rtl_lp/twm_sram_1p_256x64.v
rtl_rf64/twm_sram_1r1w_128x64.v
rtl/twm_sync.v
rtl/twm_top.v
