# deliberate test bug: a prerequisite named before its variable is set
check-make-late-variable: $(MAKE_LATE_VARIABLE)
MAKE_LATE_VARIABLE := tests/make/prerequisites.py
