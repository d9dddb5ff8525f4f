# C++ REFERENCE MODEL, TCAM MODEL AND TRAFFIC GENERATORS

BUILD          ?= build
KT_MODEL_DIR   := model/cpp
KT_MODEL_OUT   := $(BUILD)/model
KT_MODEL_SRC   := $(KT_MODEL_DIR)/kt_formats.cpp $(KT_MODEL_DIR)/tcam_model.cpp $(KT_MODEL_DIR)/reference.cpp \
                  $(KT_MODEL_DIR)/traffic.cpp $(KT_MODEL_DIR)/kt_dpi.cpp
KT_MODEL_HDR   := $(wildcard $(KT_MODEL_DIR)/*.h)
KT_MODEL_OBJ   := $(patsubst $(KT_MODEL_DIR)/%.cpp,$(KT_MODEL_OUT)/obj/%.o,$(KT_MODEL_SRC))
KT_MODEL_LIB   := $(KT_MODEL_OUT)/libktmodel.a
KT_CXX         ?= g++
KT_CXXFLAGS    ?= -std=c++17 -O2 -Wall -Wextra -fPIC

.PHONY: model-lib model-test packer-model-test

model-lib: $(KT_MODEL_LIB)

$(KT_MODEL_OUT)/obj/%.o: $(KT_MODEL_DIR)/%.cpp $(KT_MODEL_HDR)
	@mkdir -p $(dir $@)
	$(KT_CXX) $(KT_CXXFLAGS) -c $< -o $@

$(KT_MODEL_LIB): $(KT_MODEL_OBJ)
	rm -f $@
	ar rcs $@ $^

$(KT_MODEL_OUT)/test_model: $(KT_MODEL_DIR)/test_model.cpp $(KT_MODEL_LIB) $(KT_MODEL_HDR)
	$(KT_CXX) $(KT_CXXFLAGS) $< $(KT_MODEL_LIB) -o $@

# The test program reads its vectors from tests/cases, so it runs from the repository root
model-test: $(KT_MODEL_OUT)/test_model packer-model-test
	$(KT_MODEL_OUT)/test_model tests/cases

# PRIORITY RULES OF THE PACKER MODEL
# Each planted fault must fail its own check and no other.
KT_PACKER_MODEL := $(KT_MODEL_OUT)/packer_model
KT_PLANTS       := reserve:priority admitted from its reserve under overload;rate:at most two priority admissions in 75 cycles;yield:a priority admission never ends a waiting head

$(KT_PACKER_MODEL): $(KT_MODEL_DIR)/packer_model.cpp $(KT_MODEL_DIR)/traffic.cpp $(KT_MODEL_DIR)/kt_formats.cpp \
                    $(KT_MODEL_DIR)/tcam_model.cpp $(KT_MODEL_HDR)
	@mkdir -p $(dir $@)
	$(KT_CXX) -std=c++17 -O2 -Wall -Wextra -o $@ $(filter %.cpp,$^)

packer-model-test: $(KT_PACKER_MODEL)
	$(KT_PACKER_MODEL) --selftest > $(KT_MODEL_OUT)/packer_selftest.log 2>&1 || \
	  { cat $(KT_MODEL_OUT)/packer_selftest.log; echo "packer model: priority rules failed"; exit 1; }
	@tail -n 1 $(KT_MODEL_OUT)/packer_selftest.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	  { echo "packer model: no pass line"; exit 1; }
	@tail -n 1 $(KT_MODEL_OUT)/packer_selftest.log
	@IFS=';'; for entry in $$(echo '$(KT_PLANTS)'); do \
	  plant=$${entry%%:*}; check=$${entry#*:}; log=$(KT_MODEL_OUT)/packer_plant_$$plant.log; \
	  if $(KT_PACKER_MODEL) --selftest --plant $$plant > $$log 2>&1; then \
	    echo "planted fault $$plant not caught"; exit 1; fi; \
	  if [ "$$(grep -c '^FAIL' $$log)" != 1 ] || ! grep -qF "FAIL $$check:" $$log; then \
	    echo "planted fault $$plant: expected only '$$check' to fail"; cat $$log; exit 1; fi; \
	  echo "planted fault $$plant caught: $$(grep '^FAIL' $$log)"; \
	done
