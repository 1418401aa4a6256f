MODEL_BUILD ?= build/model
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -Wall -Wextra -Wpedantic
MODEL_BIN := $(MODEL_BUILD)/osrad_model
MODEL_TEST_BIN := $(MODEL_BUILD)/osrad_model_test
UNIT_VECTORS ?= build/units
UNIT_SEED ?= 1
UNIT_COUNT ?= 2000

$(MODEL_BIN): model/osrad_model.c model/main.c model/osrad_model.h
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/osrad_model.c model/main.c

$(MODEL_TEST_BIN): model/osrad_model.c model/osrad_model_test.c model/osrad_model.h
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/osrad_model.c model/osrad_model_test.c

.PHONY: model-bin model-test cases unit-vectors

model-bin: $(MODEL_BIN)

model-test: $(MODEL_TEST_BIN)
	$(MODEL_TEST_BIN)

cases: $(MODEL_BIN) tests/cases/cases.txt
	rm -f tests/cases/*.in.hex tests/cases/*.out0.hex tests/cases/*.out1.hex tests/cases/*.stats
	$(MODEL_BIN) case tests/cases/cases.txt tests/cases

unit-vectors: $(MODEL_BIN)
	rm -rf $(UNIT_VECTORS)
	$(MODEL_BIN) units $(UNIT_SEED) $(UNIT_COUNT) $(UNIT_VECTORS)
