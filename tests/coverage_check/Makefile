check:
	./run

# The faulty copy must fail, so this target succeeds only when the check catches the fault.
fault:
	./run --fault ../faults/coverage_unreached.py

.PHONY: check fault
