# ============================================================================
# CMakeLists.txt
# Bit-exact beamformer model and its unit tests
# ============================================================================
cmake_minimum_required(VERSION 3.16)
project(mvbf_model CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_package(Threads REQUIRED)

# ----------------------------------------------------------------------------
# Library and command-line model
# ----------------------------------------------------------------------------
add_library(mvbf STATIC src/stages.cpp src/solve.cpp src/frame.cpp)
target_include_directories(mvbf PUBLIC include)
target_compile_options(mvbf PRIVATE -Wall -Wextra)
target_link_libraries(mvbf PUBLIC Threads::Threads)

add_executable(mvbf_model src/mvbf_model.cpp)
target_link_libraries(mvbf_model PRIVATE mvbf)
target_compile_options(mvbf_model PRIVATE -Wall -Wextra)

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
# Testbenches that pull the library in with add_subdirectory can switch these off
option(MVBF_MODEL_TESTS "Build the model unit tests" ON)
if(NOT MVBF_MODEL_TESTS)
  return()
endif()
enable_testing()
add_executable(model_tests test/test_main.cpp test/checks.cpp)
target_link_libraries(model_tests PRIVATE mvbf)
target_compile_options(model_tests PRIVATE -Wall -Wextra)
target_compile_definitions(model_tests PRIVATE
  MVBF_CASES_DIR="${CMAKE_CURRENT_SOURCE_DIR}/../tests/cases")

set(MODEL_TESTS
  recip_range
  recip_check_catches_table_only
  covariance_pairing
  covariance_check_catches_sum_error
  axial_sums_direct
  axial_check_catches_replicated_edge
  axial_zero_neighbours
  axial_full_scale
  axial_bound_check_catches_wide_sum
  axial_line_matches_stages
  axial_off_unchanged
  axial_off_check_catches_mode_on
  case_axial_field
  solve_zero_input
  solve_zero_check_catches_missing_flag
  solve_tiny_pivots
  solve_width_check_catches_overflow
  solve_full_scale_coherent
  solve_ill_conditioned
  solve_accuracy_check_catches_narrow_weights
  ranges_normal_data
  ranges_check_catches_rb_overflow
  cases_match_model
  cases_check_catches_changed_pixel)
foreach(name ${MODEL_TESTS})
  add_test(NAME ${name} COMMAND model_tests ${name})
endforeach()
