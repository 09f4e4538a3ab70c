.PHONY: accounting

# routed buffers by origin and power at the workload by group, from the build and its sign-off
accounting:
	$(PYTHON) flow/accounting.py --build build --signoff build/signoff > build/accounting.rst
	@cat build/accounting.rst
