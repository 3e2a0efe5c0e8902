.PHONY: model-test phasor-table phasor-table-check

test: model-test

model-test:
	mkdir -p $(BUILD)/model
	$(PYTHON) -m pytest -q -o cache_dir=$(BUILD)/model/pytest_cache model

phasor-table:
	$(PYTHON) model/gen_phasor_table.py

phasor-table-check:
	$(PYTHON) model/gen_phasor_table.py --check
