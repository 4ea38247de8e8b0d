`verilator_config
// Only ts_now[25:6] is the tick, the rest of the bus is unused by design
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_calendar.v" -match "*'ts_now'*"
// The low product bits of the divide-by-constant are the discarded fraction
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_calendar.v" -match "*'page_product'*"
