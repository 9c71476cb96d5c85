# Hand-off views
.PHONY: views

views: $(BUILD)/views/ebtrack_fast.lib

$(BUILD)/views/ebtrack_slow.lib: $(BUILD)/final.odb $(BUILD)/final.gds $(call sources,flow/views.tcl flow/settings.tcl $(SDC))
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_slow.log

$(BUILD)/views/ebtrack_fast.lib: $(BUILD)/views/ebtrack_slow.lib
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_fast.log
