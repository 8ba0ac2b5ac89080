# Release 1.5 priority run

# The partition bench's run priority must pass on the release 1.5 RTL with
# every other run. It must fail on copies in which the right candidate wins
# whenever it matches, or the mismatch counts are compared the wrong way
# round, in every contest, and on such copies of the contest above each of
# the two that the sign-off's mutation run drew. The same damage in those
# two contests is run and listed: no window lets both sides of them match.
.PHONY: test-r15-priority
test-r15-priority: $(R15_SRC)/sources.stamp
	tests/faults/r15_priority.sh
