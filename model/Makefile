BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Werror
CASES ?= ../tests/cases

LIBRARY_SOURCES := $(wildcard src/*.cpp)
LIBRARY_OBJECTS := $(patsubst src/%.cpp,$(BUILD)/%.o,$(LIBRARY_SOURCES))
HEADER := include/rtx/model.hpp

.PHONY: all test bad goodput clean
all: $(BUILD)/librtx.a $(BUILD)/unit_tests $(BUILD)/goodput $(BUILD)/goodput_compare

$(BUILD)/%.o: src/%.cpp $(HEADER)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -Iinclude -c $< -o $@

$(BUILD)/librtx.a: $(LIBRARY_OBJECTS)
	ar rcs $@ $^

$(BUILD)/unit_tests: tests/unit_tests.cpp $(BUILD)/librtx.a $(HEADER)
	$(CXX) $(CXXFLAGS) -Iinclude $< $(BUILD)/librtx.a -o $@

$(BUILD)/goodput: tools/goodput.cpp $(BUILD)/librtx.a $(HEADER)
	$(CXX) $(CXXFLAGS) -Iinclude $< $(BUILD)/librtx.a -pthread -o $@

$(BUILD)/goodput_compare: tools/goodput_compare.cpp tools/goodput_compare.hpp $(BUILD)/librtx.a $(HEADER)
	$(CXX) $(CXXFLAGS) -Iinclude $< $(BUILD)/librtx.a -pthread -o $@

# UNIT TESTS AND SCENARIOS
test: $(BUILD)/unit_tests
	$(BUILD)/unit_tests --cases $(CASES)

# every scenario under bad/ must be rejected
bad: $(BUILD)/unit_tests
	$(BUILD)/unit_tests --expect-fail $(CASES)/bad

goodput: $(BUILD)/goodput
	$(BUILD)/goodput --all

clean:
	rm -rf $(BUILD)
