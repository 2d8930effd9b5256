check:
	./run

# The faulty copy must fail, so this target succeeds only when the check catches both faults.
fault:
	./run --fault ../faults/bad_floorplan.py

.PHONY: check fault
