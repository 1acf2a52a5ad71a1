# 1.1 GHZ GRADE: OWN CHECKS, HOT SPOT AND HAND-OFF
GRADE_CHECK_TARGETS :=

.PHONY: hotspot-power-1100
hotspot-power-1100:
	@echo "hot-spot runs of the grade are not written yet"; false
