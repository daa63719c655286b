# Murphi protocol models

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4
export BUILD THREADS

# bank pipeline profiles
CONTROL := 0
DATA := 1
PAIRS := 2
STREAMS := 3

.PHONY: model model-faults clean

model:
	@echo "== lds_messages"
	@./check.sh lds_messages 0 0
	@echo "== lds_bank_pipeline control, data, pairs, streams"
	@./check.sh lds_bank_pipeline $(CONTROL) 0
	@./check.sh lds_bank_pipeline $(DATA) 0
	@./check.sh lds_bank_pipeline $(PAIRS) 0
	@./check.sh lds_bank_pipeline $(STREAMS) 0

# each run must fail with its planted fault
model-faults:
	@echo "== lds_messages planted faults"
	@./check.sh lds_messages 0 1 "access overtakes an older request of its unit"
	@./check.sh lds_messages 0 2 "no grant for the offer that is due again"
	@./check.sh lds_messages 0 3 "request arrives with no room"
	@./check.sh lds_messages 0 4 "every lane waiting for its grant is in the offer loop once"
	@echo "== lds_bank_pipeline planted faults"
	@./check.sh lds_bank_pipeline $(STREAMS) 1 "read-modify-write operand is a sum not yet ready"
	@./check.sh lds_bank_pipeline $(STREAMS) 2 "oldest request refused too often at the bank"
	@./check.sh lds_bank_pipeline $(DATA) 3 "read does not return the youngest value"
	@./check.sh lds_bank_pipeline $(STREAMS) 4 "oldest request refused too often at the bank"

clean:
	rm -rf $(BUILD)
