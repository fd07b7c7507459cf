# llc_tag hand-off views

# Hand-off views, each timing view in a session of its own, from the finished
# layout in VIEWS_LAYOUT_DIR (by default FLOW_BUILD, from make final). The layout
# is taken as it is and only read: make views never rebuilds it, and writes
# nothing into its folder, so that the views can be written from a layout built
# elsewhere. Name that folder by VIEWS_LAYOUT_DIR, not FLOW_BUILD, which would
# also point flow/flow.mk's stage rules and stamps at it.
VIEWS_DIR ?= $(abspath $(FLOW_DIR)/../build/views)
VIEWS_COMMITTED ?= $(abspath $(FLOW_DIR)/../views)
VIEWS_LAYOUT_DIR ?= $(FLOW_BUILD)
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_LAYOUT = $(addprefix $(VIEWS_LAYOUT_DIR)/,final.odb final.spef final.gds)
VIEWS_CORNERS = ss tt ff
VIEW_RUN = env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(VIEWS_LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEW_SOURCES = $(call stamp,$(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl) $(VIEWS_DIR)/layout.txt
VIEW_FUNC_SDC = $(call stamp,$(FLOW_DIR)/../constraints/func.sdc)

.PHONY: views views-commit VIEWS_FORCE
VIEWS_FORCE:

# Which layout the views come from: its files' paths, sizes and dates, rewritten
# only when they change. It stands for the layout's files, whose own rules
# (flow/flow.mk) would otherwise rebuild them.
$(VIEWS_DIR)/layout.txt: VIEWS_FORCE
	@mkdir -p $(VIEWS_DIR)/logs
	@for file in $(VIEWS_LAYOUT); do \
		[ -f $$file ] || { echo "views: no $$file; build the layout first (make final)"; exit 1; }; \
	done
	@stat -L -c '%n %s %Y' $(VIEWS_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(VIEWS_DIR)/llc_tag_,$(addsuffix .lib,$(VIEWS_CORNERS))): $(VIEWS_DIR)/llc_tag_%.lib: $(VIEW_SOURCES) $(VIEW_FUNC_SDC)
	VIEW=$* $(VIEW_RUN) -log $(VIEWS_DIR)/logs/views_$*.log $(FLOW_DIR)/views.tcl

# the functional SDC, abstract, netlist, parasitics and layout
VIEWS_FUNC = $(addprefix $(VIEWS_DIR)/llc_tag,_func.sdc .lef .v .spef .gds)
$(VIEWS_FUNC) &: $(VIEW_SOURCES) $(VIEW_FUNC_SDC)
	VIEW=func $(VIEW_RUN) -log $(VIEWS_DIR)/logs/views_func.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/llc_tag_shift.sdc: $(VIEW_SOURCES) $(call stamp,$(FLOW_DIR)/../constraints/shift.sdc)
	VIEW=shift $(VIEW_RUN) -log $(VIEWS_DIR)/logs/views_shift.log $(FLOW_DIR)/views.tcl

# scan chain order, as placement wrote it
$(VIEWS_DIR)/llc_tag_scan_chains.txt: $(VIEWS_DIR)/layout.txt
	cp $(VIEWS_LAYOUT_DIR)/scan_chains.txt $@

views: $(addprefix $(VIEWS_DIR)/llc_tag_,$(addsuffix .lib,$(VIEWS_CORNERS))) $(VIEWS_FUNC) $(VIEWS_DIR)/llc_tag_shift.sdc \
	$(VIEWS_DIR)/llc_tag_scan_chains.txt

# Copy the abstract and the timing views into the committed folder views/, after
# bringing them up to date. Commit them from the signed-off layout only:
# [[rebuilt]] compares views/ with build/views.
VIEWS_COMMIT = llc_tag.lef $(addprefix llc_tag_,$(addsuffix .lib,$(VIEWS_CORNERS)))
views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMIT))
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/
