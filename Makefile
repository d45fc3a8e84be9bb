# Top-level targets of Sittella-RSD. Build outputs go to build/.

TOP    := sittella_rsd
CONFIG := signoff/$(TOP).toml
BUILD  := build

.PHONY: all ci bench mutants early signoff clean

all: place

# TOOLS, MODEL, UNIT TESTS AND LAYOUT FLOW
-include tools/tools.mk
-include model/model.mk
-include tests/unit/unit.mk
-include flow/flow.mk

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
