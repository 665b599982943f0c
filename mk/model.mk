# PROTOCOL MODELS
# Outside continuous integration: the model checker is a Debian package that CI does not install.
.PHONY: model
model:
	bash model/murphi/run_models.sh
