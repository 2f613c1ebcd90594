# PATH RECORD
# Endpoint slacks by unit and class and the worst path of each class, on a routed layout with its
# parasitics: setup at SS, hold at SS and FF, in both modes. One corner per session, as the sign-off
# times them. An empty PATH_RECORD_PERIOD leaves the constraints at their own 711 ps. On a placed
# layout PATH_RECORD_SPEF is left empty, and the wires are estimated with the kit's layer values.
PATH_RECORD_DEF ?=
PATH_RECORD_SPEF ?=
PATH_RECORD_RC ?= $(KIT_DIR)/setRC.tcl
PATH_RECORD_PERIOD ?=
PATH_RECORD_OUT ?=
PATH_RECORD_THREADS ?= 4
PATH_RECORD_LIB_DIR ?= $(KIT_DIR)/lib

path_record_libraries = $(filter-out %FAKE.lib,$(wildcard $(PATH_RECORD_LIB_DIR)/asap7sc7p5t_*_$(1)_nldm_*)) \
  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# A CORE_PERIOD left in the caller's environment would reach the constraints, so it is removed when
# no period is given.
path_record_period = $(if $(PATH_RECORD_PERIOD),CORE_PERIOD=$(PATH_RECORD_PERIOD),-u CORE_PERIOD)

# Mode and corner
define path_record_session
	env $(path_record_period) PATH_RECORD_MODE=$(1) PATH_RECORD_CORNER=$(2) PATH_RECORD_LEFS="$(PICTURE_LEFS)" \
	  PATH_RECORD_LIBS="$(call path_record_libraries,$(2))" PATH_RECORD_DEF=$(PATH_RECORD_DEF) \
	  PATH_RECORD_SPEF=$(PATH_RECORD_SPEF) PATH_RECORD_RC=$(PATH_RECORD_RC) PATH_RECORD_SDC=$(FLOW_ROOT)/constraints/$(1).sdc \
	  PATH_RECORD_ENDPOINTS=$(PATH_RECORD_OUT)/$(1)_$(2)_endpoints.txt PATH_RECORD_PATHS=$(PATH_RECORD_OUT)/$(1)_$(2)_paths.txt \
	  $(pin_cpus) $(PNR_EXE) -threads $(PATH_RECORD_THREADS) -exit $(FLOW_ROOT)/checks/path_record.tcl \
	  < /dev/null > $(PATH_RECORD_OUT)/$(1)_$(2).log 2>&1 \
	  && grep -q "^path record $(1) $(2): written" $(PATH_RECORD_OUT)/$(1)_$(2).log \
	  && grep "^path record $(1) $(2): " $(PATH_RECORD_OUT)/$(1)_$(2).log \
	  || { grep -m 1 "^FAIL path record" $(PATH_RECORD_OUT)/$(1)_$(2).log || tail -5 $(PATH_RECORD_OUT)/$(1)_$(2).log; exit 1; };
endef

.PHONY: path-record
path-record:
	@for input in "PATH_RECORD_DEF $(PATH_RECORD_DEF)" \
	  $(if $(PATH_RECORD_SPEF),"PATH_RECORD_SPEF $(PATH_RECORD_SPEF)","PATH_RECORD_RC $(PATH_RECORD_RC)") \
	  $(foreach file,$(call path_record_libraries,SS) $(call path_record_libraries,FF),"Liberty $(file)"); do \
	  set -- $$input; test -s "$$2" || { echo "FAIL path record: $$1 '$$2' is no file"; exit 1; }; \
	done
	@test -n "$(filter-out %fake%,$(call path_record_libraries,SS))" -a -n "$(filter-out %fake%,$(call path_record_libraries,FF))" \
	  || { echo "FAIL path record: no SS or FF Liberty files in $(PATH_RECORD_LIB_DIR)"; exit 1; }
	@case "$(PATH_RECORD_OUT)" in build/?*|$(FLOW_ROOT)/build/?*) ;; \
	  *) echo "FAIL path record: PATH_RECORD_OUT '$(PATH_RECORD_OUT)' is no folder under build/"; exit 1;; esac
	rm -rf $(PATH_RECORD_OUT) && mkdir -p $(PATH_RECORD_OUT)
	@$(foreach mode,func shift,$(foreach corner,SS FF,$(call path_record_session,$(mode),$(corner))))
	$(PYTHON) $(FLOW_ROOT)/checks/path_record.py $(PATH_RECORD_OUT) --period $(or $(PATH_RECORD_PERIOD),711) \
	  --out $(PATH_RECORD_OUT)/summary.txt > $(PATH_RECORD_OUT)/summary.log \
	  || { cat $(PATH_RECORD_OUT)/summary.log; exit 1; }
	head -9 $(PATH_RECORD_OUT)/summary.txt
