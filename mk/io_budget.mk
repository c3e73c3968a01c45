# I/O BUDGETS
IO_BUDGET := python3 flow/io_budget.py --cells /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json

CI_CHECKS += io-budget io-budget-selftest

.PHONY: io-budget io-budget-selftest

io-budget:
	@$(IO_BUDGET) | grep '^RESULT\|^note'; exit $${PIPESTATUS[0]}

# Planted faults in copies of the RTL, LPF, section and scenarios, and a missing timing file
io-budget-selftest:
	@rm -rf $(BUILD)/io_budget
	@$(IO_BUDGET) --selftest $(BUILD)/io_budget
