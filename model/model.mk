# Reference model: library, short check for CI, long runs
MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_JOBS ?= 8
MODEL_CXX ?= g++
MODEL_CC ?= gcc
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
MODEL_CFLAGS ?= -std=c11 -O2 -Wall -Wextra -Werror

MODEL_SRC := $(wildcard $(MODEL_DIR)/src/*.cpp)
MODEL_OBJ := $(patsubst $(MODEL_DIR)/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SRC))
MODEL_HDR := $(wildcard $(MODEL_DIR)/src/*.h $(MODEL_DIR)/include/*.h)
MODEL_LIB := $(MODEL_BUILD)/libple_model.a
MODEL_INC := -I$(MODEL_DIR)/include -I$(MODEL_DIR)/src

.PHONY: model-lib model-short model-long

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/obj/%.o: $(MODEL_DIR)/src/%.cpp $(MODEL_HDR)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -fPIC $(MODEL_INC) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJ)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/longrun: $(MODEL_DIR)/longrun.cpp $(MODEL_LIB) $(MODEL_HDR)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INC) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/api_check: $(MODEL_DIR)/test/api_check.c $(MODEL_LIB) $(MODEL_HDR)
	$(MODEL_CC) $(MODEL_CFLAGS) -I$(MODEL_DIR)/include -c $< -o $(MODEL_BUILD)/obj/api_check.o
	$(MODEL_CXX) $(MODEL_BUILD)/obj/api_check.o $(MODEL_LIB) -o $@

# the corrupted loopback and a model given a later hold-off must be caught,
# or the check proves nothing
model-short: $(MODEL_BUILD)/longrun $(MODEL_BUILD)/api_check
	$(MODEL_BUILD)/api_check
	! $(MODEL_BUILD)/api_check corrupt
	! $(MODEL_BUILD)/api_check late_holdoff
	$(MODEL_BUILD)/longrun short

model-long: $(MODEL_BUILD)/longrun
	@mkdir -p $(MODEL_BUILD)/long runs
	$(MODEL_BUILD)/longrun long -j $(MODEL_JOBS) -d $(MODEL_BUILD)/long -o runs/model-long.md
