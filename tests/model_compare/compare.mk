.PHONY: model-compare model-compare-bad

model-compare:
	python3 tests/model_compare/run.py

# The model with launch_ready one cycle late must be caught.
model-compare-bad:
	python3 tests/model_compare/run.py --bad
