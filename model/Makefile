# =============================================================================
# Makefile
# C reference model, self-test and test vectors
# =============================================================================

BUILD  := ../build/model
CASES  := ../tests/cases

CC     := gcc
CFLAGS := -std=c11 -O2 -Wall -Wextra -Werror

COMMON := arith.c network.c weight_image.c frame.c synthetic.c
HEADER := jaleo_model.h

.PHONY: model-test cases clean

model-test: $(BUILD)/model_test
	$(BUILD)/model_test

cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(CASES)

$(BUILD)/%: %.c $(COMMON) $(HEADER) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< $(COMMON)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
