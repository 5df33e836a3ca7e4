# Continuous integration: the function checks, the flow through placement with
# its checks, and the equivalence of the placed netlist with the RTL

.PHONY: ci

CI_DIR := build/ci

ci:
	@mkdir -p $(CI_DIR)
	bash scripts/ci_steps.sh $(CI_DIR)
