check:
	./run

# The damaged views must fail, so this target succeeds only when the check catches every
# planted fault.
fault:
	./run --fault ../faults/bad_views.py

.PHONY: check fault
