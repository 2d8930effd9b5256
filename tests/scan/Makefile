check:
	./run

# The faulty copies must fail and the clean netlist pass, so this target succeeds only when
# the check catches both faults.
fault:
	./run --fault ../faults/scan_chain_faults.py

.PHONY: check fault
