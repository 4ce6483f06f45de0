# Reference model and test cases

.PHONY: model model-check

model:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py
