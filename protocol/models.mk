model:
	protocol/run_models.sh
