cmake_minimum_required(VERSION 3.16)
project(tureen_model CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra -Werror)

add_library(tureen_model
  src/hash.cpp
  src/dictionary.cpp
  src/case_file.cpp
  src/engine.cpp
  src/output.cpp)
target_include_directories(tureen_model PUBLIC include)

add_executable(tureen-model src/driver.cpp)
target_link_libraries(tureen-model PRIVATE tureen_model)

# UNIT TESTS
enable_testing()
foreach(name hash dictionary columns faults join driver)
  add_executable(test_${name} tests/test_${name}.cpp)
  target_link_libraries(test_${name} PRIVATE tureen_model)
  add_test(NAME ${name} COMMAND test_${name})
  set_tests_properties(${name} PROPERTIES TIMEOUT 120)
endforeach()
set_tests_properties(driver PROPERTIES ENVIRONMENT "TUREEN_MODEL=$<TARGET_FILE:tureen-model>")

# TRACE EVENTS
add_executable(test_trace_events tests/test_trace_events.cpp)
target_link_libraries(test_trace_events PRIVATE tureen_model)
add_test(NAME trace_events COMMAND test_trace_events)
set_tests_properties(trace_events PROPERTIES TIMEOUT 120)

# COLLATION
add_executable(test_collation tests/test_collation.cpp)
target_link_libraries(test_collation PRIVATE tureen_model)
add_test(NAME collation COMMAND test_collation)
set_tests_properties(collation PROPERTIES TIMEOUT 120)

# CASE FILES
add_test(NAME cases COMMAND ${CMAKE_CURRENT_SOURCE_DIR}/run_cases.sh ${CMAKE_CURRENT_BINARY_DIR}/cases
  $<TARGET_FILE:tureen-model>)
set_tests_properties(cases PROPERTIES TIMEOUT 600)

# GENERATOR
find_program(PYTHON3 python3 REQUIRED)
add_test(NAME generator COMMAND ${PYTHON3} ${CMAKE_CURRENT_SOURCE_DIR}/../tests/gen/test_make_cases.py
  $<TARGET_FILE:tureen-model>)
set_tests_properties(generator PROPERTIES TIMEOUT 900)
