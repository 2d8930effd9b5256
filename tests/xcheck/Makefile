check:
	./run

# The patched copy must fail, so this target succeeds only when the check catches the fault.
fault:
	./run --fault ../faults/kicker_valid_no_reset.patch

.PHONY: check fault
