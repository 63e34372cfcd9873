# HAND-OFF VIEWS
# Each revision's views go to build/handoff/REVISION/LEVEL/, written from the
# routed results of the level and its own sign-off run, never from a rebuild:
# the inputs are judged by content, so a missing or changed one stops the
# target here and no layout stage runs. Sessions are laypnr sessions of 4
# threads, one corner each, and their logs go to build/handoff/work/.
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff/timing.tcl flow/common/abstract.tcl flow/common/platform.tcl \
  flow/common/util.tcl flow/common/settings.tcl scripts/handoff_inputs.tcl scripts/check_common.tcl tools/handoff.mk

handoff_design.slice := mattoon_slice
handoff_design.top := mattoon_p2p
handoff_final.base.slice := $(SLICE_FINAL)
handoff_final.base.top := $(TOP_FINAL)
handoff_final.eco.slice := $(ECO_SLICE_FINAL)
handoff_final.eco.top := $(ECO_TOP_FINAL)
handoff_signoff.base.slice := build/signoff/slice
handoff_signoff.base.top := build/signoff/top
handoff_signoff.eco.slice := build/signoff/slice_eco
handoff_signoff.eco.top := build/signoff/top_eco
handoff_chains.base.slice := $(SLICE_LAYOUT)/9_cts.chains
handoff_chains.base.top := $(TOP_FINAL_LAYOUT)/9_cts.chains
handoff_chains.eco.slice := $(ECO_SLICE_LAYOUT)/9_cts.chains
handoff_chains.eco.top := $(TOP_FINAL_LAYOUT)/9_cts.chains

# The slice's views are those that the top was laid out and signed off on.
# The top's are written here, as the slice's are, from its routed database.
handoff_views = $(addprefix $(1)/$(2),.lef _SS.lib _TT.lib _FF.lib)

# $(call handoff_env,revision,level)
handoff_env = LEVEL=$(2) DESIGN_NAME=$(handoff_design.$(2)) SDC_FILE=constraints/$(2).sdc NUM_CORES=$(HANDOFF_THREADS) \
  RESULTS_DIR=$(HANDOFF)/work/$(1)/$(2) REPORTS_DIR=$(HANDOFF)/work/$(1)/$(2) \
  SLICE_CELL=mattoon_slice SLICE_ABSTRACT_DIR=$(HANDOFF)/$(1)/slice

# $(call handoff_session,revision,level,script,log,variables,outputs): a
# session that fails takes its outputs with it, so that no part of them is
# handed off.
define handoff_session
mkdir -p $(HANDOFF)/work/$(1)/$(2)
$(5) $(call handoff_env,$(1),$(2)) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(3) \
  > $(HANDOFF)/work/$(1)/$(2)/$(4).log 2>&1 || { tail -20 $(HANDOFF)/work/$(1)/$(2)/$(4).log; rm -f $(6); exit 1; }
endef

# $(call handoff_level,revision,level)
define handoff_level
handoff_inputs.$(1).$(2) := $(addprefix $(handoff_final.$(1).$(2))/$(handoff_design.$(2)),.odb .def .gds .v) \
  $(handoff_chains.$(1).$(2)) flow/$(2)/pin_order.txt $(handoff_signoff.$(1).$(2))/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff.$(1).$(2))/parasitics/$(corner).spef) \
  $(if $(filter slice,$(2)),$(call handoff_views,$(handoff_final.$(1).$(2)),$(handoff_design.$(2))))
handoff_copies.$(1).$(2) := $(addprefix $(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2)),.odb .def .gds .v .chains) \
  $(HANDOFF)/$(1)/$(2)/pin_order.txt \
  $(if $(filter slice,$(2)),$(call handoff_views,$(HANDOFF)/$(1)/$(2),$(handoff_design.$(2))))
handoff_spefs.$(1).$(2) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_$(corner).spef)
handoff_sdcs.$(1).$(2) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_$(mode).sdc)
handoff_timing.$(1).$(2) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach report,setup hold summary,$(HANDOFF)/$(1)/$(2)/timing/$(mode)_$(corner)_$(report).rpt)))
handoff_files.$(1) += $$(handoff_copies.$(1).$(2)) $$(handoff_spefs.$(1).$(2)) $$(handoff_sdcs.$(1).$(2)) \
  $$(handoff_timing.$(1).$(2)) $(if $(filter top,$(2)),$(call handoff_views,$(HANDOFF)/$(1)/$(2),$(handoff_design.$(2))))

# the slice's views first, for the top's sessions
handoff_needs.$(1).$(2) := $(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2)).odb \
  $(if $(filter top,$(2)),$(call handoff_views,$(HANDOFF)/$(1)/slice,mattoon_slice))

STAMP_handoff_$(1)_$(2) = $$(handoff_inputs.$(1).$(2)) $(HANDOFF_SCRIPTS) flow/$(2)/settings.tcl constraints/$(2).sdc

.PHONY: handoff-inputs-$(1)-$(2)
handoff-inputs-$(1)-$(2):
	$(TCLSH) scripts/handoff_inputs.tcl -level $(2) -def $(handoff_final.$(1).$(2))/$(handoff_design.$(2)).def \
	  -report $(handoff_signoff.$(1).$(2))/report.json $$(handoff_inputs.$(1).$(2))
build/stamps/handoff_$(1)_$(2).sha: handoff-inputs-$(1)-$(2)

# COPIES
$$(handoff_copies.$(1).$(2)) &: build/stamps/handoff_$(1)_$(2).sha
	mkdir -p $(HANDOFF)/$(1)/$(2)
	{ cp $(addprefix $(handoff_final.$(1).$(2))/$(handoff_design.$(2)),.odb .def .gds .v) \
	    $(if $(filter slice,$(2)),$(call handoff_views,$(handoff_final.$(1).$(2)),$(handoff_design.$(2)))) \
	    $(HANDOFF)/$(1)/$(2)/ \
	  && cp $(handoff_chains.$(1).$(2)) $(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2)).chains \
	  && cp flow/$(2)/pin_order.txt $(HANDOFF)/$(1)/$(2)/pin_order.txt; } || { rm -f $$(handoff_copies.$(1).$(2)); exit 1; }

$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_%.spef: build/stamps/handoff_$(1)_$(2).sha
	mkdir -p $$(@D)
	cp $(handoff_signoff.$(1).$(2))/parasitics/$$*.spef $$@ || { rm -f $$@; exit 1; }

# CONSTRAINTS OF EACH MODE
# Written at SS, where the port budgets bind, from the mean clock arrival
# that the constraints look up on this layout.
$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_%.sdc: $$(handoff_needs.$(1).$(2)) $(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_SS.spef
	$$(call handoff_session,$(1),$(2),flow/handoff/timing.tcl,sdc_$$*,SIGNOFF_MODE=$$* CORNER=SS \
	  TIMING_DB=$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2)).odb TIMING_SPEF=$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_SS.spef \
	  TIMING_SDC=$$@,$$@)

# TIMING REPORTS
# MODE_CORNER: one session each.
$(HANDOFF)/$(1)/$(2)/timing/%_setup.rpt $(HANDOFF)/$(1)/$(2)/timing/%_hold.rpt $(HANDOFF)/$(1)/$(2)/timing/%_summary.rpt: \
  $$(handoff_needs.$(1).$(2)) $$(handoff_spefs.$(1).$(2))
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),flow/handoff/timing.tcl,timing_$$*,\
	  SIGNOFF_MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) \
	  TIMING_DB=$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2)).odb \
	  TIMING_SPEF=$(HANDOFF)/$(1)/$(2)/$(handoff_design.$(2))_$$(lastword $$(subst _, ,$$*)).spef \
	  TIMING_STEM=$$(@D)/$$*,$$(@D)/$$*_setup.rpt $$(@D)/$$*_hold.rpt $$(@D)/$$*_summary.rpt)
endef

# $(call handoff_top_views,revision): the top's LEF and timing views, each
# corner in a session of its own on the slice's views, as for the slice. The
# session leaves its copy of the constraints beside the views, so it is
# moved to the logs.
define handoff_top_views
$(HANDOFF)/$(1)/top/mattoon_p2p_%.lib: $$(handoff_needs.$(1).top) $(HANDOFF)/$(1)/top/mattoon_p2p_%.spef
	$$(call handoff_session,$(1),top,flow/common/abstract.tcl,abstract_$$*,CORNER=$$* \
	  ABSTRACT_DB=$(HANDOFF)/$(1)/top/mattoon_p2p.odb ABSTRACT_SPEF=$(HANDOFF)/$(1)/top/mattoon_p2p_$$*.spef,\
	  $$@ $$(if $$(filter SS,$$*),$$(@D)/mattoon_p2p.lef) $$(@D)/abstract_$$*.sdc)
	mv $(HANDOFF)/$(1)/top/abstract_$$*.sdc $(HANDOFF)/work/$(1)/top/
$(HANDOFF)/$(1)/top/mattoon_p2p.lef: $(HANDOFF)/$(1)/top/mattoon_p2p_SS.lib ;
endef

$(foreach revision,base eco,$(foreach level,slice top,$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,base eco,$(eval $(call handoff_top_views,$(revision))))

# REVISIONS
# Every file of the revision must be there and not empty, and nothing else
# may stand beside them. The checksums go with the views.
define handoff_revision
handoff-$(1): $$(handoff_files.$(1))
	@status=0; \
	for file in $$(handoff_files.$(1)); do \
	  [ -s $$$$file ] || { echo "hand-off file missing or empty: $$$$file"; status=1; }; \
	done; \
	for file in $$$$(find $(HANDOFF)/$(1) -type f ! -name SHA256SUMS); do \
	  case " $$(handoff_files.$(1)) " in *" $$$$file "*) ;; *) echo "hand-off folder holds a stray file: $$$$file"; status=1;; esac; \
	done; \
	exit $$$$status
	cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@find $(HANDOFF)/$(1) -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$$$5, $$$$9}'
endef

# one session at a time, also under make -j
.PHONY: handoff handoff-base handoff-eco
.NOTPARALLEL: handoff-base handoff-eco
handoff: handoff-base handoff-eco
$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))
