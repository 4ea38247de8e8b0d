rtl/macros/fakeregfile_128x64.v
rtl/twm_sram_1r1w_128x64.v
rtl/twm_cal_search.v
rtl/twm_cal_queue.v
rtl/twm_cal_bound.v
rtl/twm_cal_free.v
rtl/twm_park.v
rtl/twm_calendar.v
tests/unit/calendar/tb_calendar.sv
