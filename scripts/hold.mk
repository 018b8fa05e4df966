# ------------------------------------------------------------------------------
# hold.mk    Hold buffers of a database by path class
# ------------------------------------------------------------------------------

BUILD ?= build

LEVEL    ?= top
HOLD_ODB ?= $(BUILD)/sdm_$(LEVEL)/results/asap7/sdm_$(LEVEL)/base/6_final.odb

.PHONY: hold-classes hold-classes-fault

hold-classes:
	HOLD_ODB=$(HOLD_ODB) HOLD_LEVEL=$(LEVEL) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/hold_classes.tcl

hold-classes-fault:
	BUILD=$(BUILD) tests/hold_classes_fault.sh
