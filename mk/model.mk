MODEL_DIR     := $(BUILD)/model
MODEL_BIN     := $(MODEL_DIR)/sbdsc
MODEL_SOURCES := $(wildcard model/*.cpp)
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_FLAGS   := -std=c++17 -O2 -Wall -Wextra

.PHONY: refmodel model-selftest model-full

refmodel: $(MODEL_BIN)

$(MODEL_BIN): $(MODEL_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	g++ $(MODEL_FLAGS) -o $@ $(MODEL_SOURCES)

model-selftest: $(MODEL_BIN)
	@status=0; \
	python3 model/run_cases.py selftest --bin $(MODEL_BIN) --work $(MODEL_DIR)/selftest tests/cases/ci_*.case || status=1; \
	python3 model/crosscheck.py --bin $(MODEL_BIN) --work $(MODEL_DIR)/crosscheck tests/cases/ci_*.case || status=1; \
	exit $$status

model-full: $(MODEL_BIN)
	python3 model/run_cases.py full --bin $(MODEL_BIN) --work $(MODEL_DIR)/full \
	  --summary runs/model-full/summary.md tests/cases/full_*.case
