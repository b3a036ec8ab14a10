.PHONY: model
model:
	sh model/murphi/run.sh build/model
