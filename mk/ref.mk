# Reference model and vector files

REF_BUILD := build/ref

.PHONY: ref
ref:
	@echo "ref: model tests"
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -p no:cacheprovider -v -s tests/model
	@echo "ref: regenerate vector files in $(REF_BUILD)/vectors"
	rm -rf $(REF_BUILD)/vectors
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/gen_vectors.py --out $(REF_BUILD)/vectors
	@for file in $(REF_BUILD)/vectors/vectors_*.txt tests/cases/vectors_*.txt; do \
	  name=$$(basename $$file); \
	  cmp -s $(REF_BUILD)/vectors/$$name tests/cases/$$name || { echo "ref: $$name differs from its generator"; exit 1; }; \
	done
	@echo "ref: committed vector files match the generator"
