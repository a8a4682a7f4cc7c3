.PHONY: test
test: ## CI: sign-off function checks, tile flow to global placement, top synthesis, early sign-off, own checks
	bash scripts/ci.sh
