# llc_tag hand-off views

# hand-off views, each timing view in a session of its own
VIEWS_DIR ?= $(abspath $(FLOW_DIR)/../build/views)
VIEW_RUN = env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -exit -no_init -threads $(FLOW_THREADS)

$(VIEWS_DIR)/llc_tag_%.lib: $(FLOW_BUILD)/final.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/../constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW=$* $(VIEW_RUN) -log $(FLOW_BUILD)/logs/views_$*.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/llc_tag_func.sdc: $(FLOW_BUILD)/final.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/../constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW=func $(VIEW_RUN) -log $(FLOW_BUILD)/logs/views_func.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/llc_tag_shift.sdc: $(FLOW_BUILD)/final.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/../constraints/shift.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW=shift $(VIEW_RUN) -log $(FLOW_BUILD)/logs/views_shift.log $(FLOW_DIR)/views.tcl

views: $(addprefix $(VIEWS_DIR)/llc_tag_,ss.lib ff.lib func.sdc shift.sdc)
