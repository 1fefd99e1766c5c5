# ==========================================================================
# stage.mk  Environment for one OpenROAD stage of one level
# ==========================================================================

include $(FLOW_ROOT)/$(LEVEL)/config.mk
include $(FLOW_ROOT)/$(LEVEL)/stages.mk

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export ADDITIONAL_LEFS
export ADDITIONAL_LIBS
export FLOW_ROOT
export FLOW_BUILD
export LEVEL
export LEVEL_BUILD = $(FLOW_BUILD)/$(LEVEL)
export FLOW_THREADS
export QT_QPA_PLATFORM = offscreen

.PHONY: run
run:
	@mkdir -p $(LEVEL_BUILD)/logs $(LEVEL_BUILD)/reports
	set -o pipefail; openroad -exit -no_init -no_splash $(OPENROAD_FLAGS) -threads $(FLOW_THREADS) $(SCRIPT) 2>&1 | tee $(LOG)
