# Reference model and protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4

.PHONY: model model-test model-tools

# Run the reference-model tests
model-test:
	@$(PYTHON) -c "import pytest" 2>/dev/null || $(PYTHON) -m pip install --quiet pytest
	@mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -v -p no:cacheprovider model/tests

# Install the model checker when it is missing
model-tools:
	@command -v rumur >/dev/null 2>&1 || (echo "Installing Debian's rumur" && apt-get update && apt-get install -y rumur)
	@command -v rumur >/dev/null 2>&1 || (echo "rumur is required: apt-get install rumur" && false)

# Run every protocol model and check each expected result
model: model-test model-tools
	$(PYTHON) model/murphi/run_models.py --build $(MODEL_BUILD)/murphi --threads $(MODEL_THREADS)
