# Content stamps for stage rules
# A rule that lists a stamp in place of its input files reruns when their content
# changes, not their dates, so a fresh checkout beside a restored build/ redoes nothing.
# $(eval $(call STAMP_RULE,STAMP,INPUTS,MADE)) declares a stamp file, for instance
# $(call stamp,lane_floorplan). Its recipe runs on every make and rewrites the stamp
# (scripts/stamp.sh) only when a hash has changed; make reads the stamp's date after the
# recipe, so the rules after it run only then. MADE lists the inputs that make builds,
# such as the previous stage's result: they are made first and hashed with the rest, so
# a change reaches every later stage. Inputs that make must take as they are, and never
# rebuild, go under INPUTS only. A stage's recipe calls the ORFS step itself (do-floorplan,
# not floorplan), since ORFS's own rules compare dates again.
#
# A new stamp makes every result after it again. To adopt the stamps beside a build/ whose
# results are trusted, run make once with STAMP_TRUST=1, which dates new stamps at the
# epoch.

STAMP_DIR ?= $(CURDIR)/build/stamps

.PHONY: stamp-force

stamp = $(STAMP_DIR)/$(1).stamp

define STAMP_RULE
$(1): stamp-force $(3)
	@$(CURDIR)/scripts/stamp.sh $$@ $(2) $(3)
endef
