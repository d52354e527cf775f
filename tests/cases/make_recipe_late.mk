# deliberate test bug: a rule written by $(eval) whose recipe reads a variable set later
define make_late_recipe
check-make-late-recipe:
	@echo $(MAKE_LATE_RECIPE)
endef
$(eval $(call make_late_recipe))
MAKE_LATE_RECIPE := tests/make/prerequisites.py
