# The installed tools that the flow and the checks call
.PHONY: check-tools
check-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout verilator python3; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
