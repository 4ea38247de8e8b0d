`verilator_config
// Low bits of products and high bits of values known to fit are dropped on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter.v" -match "*'rate_triple'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter.v" -match "*'tokens_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter.v" -match "*'tokens_negated_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter.v" -match "*'park_distance'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter.v" -match "*'floor_distance'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter_refill.v" -match "*'product_low'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_meter_wait.v" -match "*'product_rounded'*"
