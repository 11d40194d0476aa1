# LANDING CHECKS

.PHONY: model-selftest signoff-ci ci

model-selftest:
	python3 model/hxe_ref.py --self-test

# SIGNOFF OPEN (exit 0) is accepted here: every miss stands in signoff/pending.
signoff-ci:
	signoff run signoff/hxe.toml --only lock,design,bench,mutants,coverage

ci:
	bash .ci/run
