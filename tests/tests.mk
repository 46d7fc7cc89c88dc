# project tests outside the layout flow

.PHONY: model-check cases ci bench

model-check:
	python3 model/check_tables.py

# the cases are generated files, and this checks that they match their generator
cases:
	python3 model/gen_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run signoff/lde.toml --only lock,design,bench

ci:
	bash tests/run_ci.sh
