# Reference model, fit program and bench cases

.PHONY: cases model-test schedule-report

# regenerate the ROM, the seed table and the bench cases
cases:
	$(PYTHON) model/gen_rcp_table.py
	$(PYTHON) model/schedule.py --emit
	$(PYTHON) model/gen_cases.py

# run the model unit tests
model-test:
	$(PYTHON) model/test_fp32.py
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_registers.py

# print the schedule figures and check them against the limits
schedule-report:
	$(PYTHON) model/schedule.py --path --check-pairs 200
