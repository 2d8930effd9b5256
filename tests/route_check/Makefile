check:
	./run

# The faulty layout, constraints and route report must fail, so this target succeeds only
# when the check catches every planted fault.
fault:
	./run --fault

.PHONY: check fault
