# Run from the repository root so that the paths in model.mk resolve.
.PHONY: model model-fault model-counterexamples
model model-fault model-counterexamples:
	$(MAKE) -C .. -f model/model.mk $@
