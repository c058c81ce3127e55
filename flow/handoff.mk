# Hand-off views of the partition and the top for chip integration

HANDOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD         ?= $(HANDOFF_ROOT)/build
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_CORES ?= 4

# The commit that the build was made from. Our own build is taken to be from
# HEAD; another build folder must name its commit (BUILD_COMMIT=...).
BUILD_COMMIT ?= $(if $(filter $(HANDOFF_ROOT)/build,$(BUILD)),$(shell git -C $(HANDOFF_ROOT) rev-parse --short HEAD))

# Inputs
# The databases and GDS that each level's sign-off configuration judges, the
# flows' mode constraints and abstract, the release sign-off runs and the flat
# timing of make check-flat, all within BUILD.
handoff_in_build = $(patsubst $(HANDOFF_ROOT)/build/%,$(BUILD)/%,$(1))
handoff_config = $(call handoff_in_build,$(HANDOFF_ROOT)/$(shell $(HANDOFF_ROOT)/scripts/checks/config_path.sh $(HANDOFF_ROOT)/signoff/$(1).toml $(2)))

.PHONY: handoff
handoff:
	@test -n "$(BUILD_COMMIT)" || { echo "HANDOFF FAIL: name the commit of $(BUILD) by BUILD_COMMIT=..."; exit 1; }
	BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) BUILD_COMMIT=$(BUILD_COMMIT) HANDOFF_CORES=$(HANDOFF_CORES) \
	  KIT_DIR=$(call handoff_in_build,$(KIT_DIR)) \
	  PORT_DB=$(call handoff_config,coho_port,odb) PORT_GDS=$(call handoff_config,coho_port,gds) \
	  TOP_DB=$(call handoff_config,coho_sch,odb) TOP_GDS=$(call handoff_config,coho_sch,gds) \
	  PORT_FINAL=$(call handoff_in_build,$(PORT_FINAL)) PORT_ABSTRACT=$(call handoff_in_build,$(PORT_ABSTRACT)) \
	  TOP_BUILD=$(call handoff_in_build,$(TOP_BUILD)) \
	  RELEASE_PORT=$(call handoff_in_build,$(RELEASE_PORT)) RELEASE_TOP=$(call handoff_in_build,$(RELEASE_TOP)) \
	  FLAT_DIR=$(call handoff_in_build,$(CHECKS_OUT))/flat \
	  $(HANDOFF_ROOT)/scripts/handoff/handoff.sh
