.PHONY: model

model:
	model/run_models.sh
