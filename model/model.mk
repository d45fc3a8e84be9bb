# REFERENCE MODEL
BUILD     ?= build
PYTHON    ?= python3
MODEL_OUT := $(BUILD)/model

.PHONY: model-test score-vectors

model-test:
	$(PYTHON) -m model.test_model

score-vectors: $(MODEL_OUT)/score_vectors.hex

$(MODEL_OUT)/score_vectors.hex: model/score_vectors.py model/rsd_model.py
	mkdir -p $(dir $@)
	$(PYTHON) -m model.score_vectors $@
