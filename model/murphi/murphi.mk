# Murphi models

# Each run uses four threads, so the runs go one after another.
model:
	bash model/murphi/check_models.sh $(BUILD)/model/murphi
