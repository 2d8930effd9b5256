check:
	./run

# The patched copy must fail, so this target succeeds only when the check catches the fault.
fault:
	./run --fault ../faults/clock_mux_rising_enable.patch

.PHONY: check fault
