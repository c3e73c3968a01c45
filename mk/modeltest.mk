MODELTEST_DIR := $(BUILD)/modeltest

.PHONY: model-test

# The runner prints no line of its own when it is killed, so the time-out gets one here.
model-test: refmodel
	@rm -rf $(MODELTEST_DIR) && mkdir -p $(MODELTEST_DIR)
	@PYTHONDONTWRITEBYTECODE=1 timeout 60 python3 tests/model/run_tests.py \
	  --bin $(BUILD)/model/sbdsc --work $(MODELTEST_DIR); \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "RESULT FAIL model-test timed out after 60 s"; fi; \
	exit $$status
