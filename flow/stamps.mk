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
#
# A stamp names the files inside the checkout by their relative paths, so a checkout in
# another folder beside the same build/ finds its stamps unchanged.
#
# make -n runs the stamp recipes too (they are marked +), so that it lists only the stages
# whose inputs changed. It writes a changed stamp, as the real run would first, but never
# a new one, so an edit taken back after a dry run still redoes its stage once. A stage
# that follows one to be made again is listed only when it has no result yet, because
# the earlier stage's new content decides.

STAMP_DIR ?= $(CURDIR)/build/stamps
STAMP_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: stamp-force

stamp = $(STAMP_DIR)/$(1).stamp

define STAMP_RULE
$(1): stamp-force $(3)
	+@$(CURDIR)/scripts/stamp.sh $$(if $$(STAMP_DRY_RUN),--dry-run) $$@ $(patsubst $(CURDIR)/%,%,$(2) $(3))
endef
