# ============================================================================
# CMakeLists.txt
# Verilator build of the solve_unit testbench
# ============================================================================
cmake_minimum_required(VERSION 3.16...3.31)
project(solve_unit_tb CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_package(verilator REQUIRED HINTS $ENV{VERILATOR_ROOT})

# The model library is the reference, built without its own tests
set(MVBF_MODEL_TESTS OFF CACHE BOOL "" FORCE)
add_subdirectory(${CMAKE_CURRENT_SOURCE_DIR}/../../../model ${CMAKE_CURRENT_BINARY_DIR}/model)

# SOLVE_SOURCES is the RTL list, semicolon-separated, from mk/solve.mk
add_executable(solve_unit_tb solve_unit_tb.cpp)
target_compile_options(solve_unit_tb PRIVATE -Wall -Wextra)
target_include_directories(solve_unit_tb PRIVATE ${CMAKE_CURRENT_SOURCE_DIR})
target_link_libraries(solve_unit_tb PRIVATE mvbf)
verilate(solve_unit_tb
  SOURCES ${SOLVE_SOURCES}
  TOP_MODULE solve_unit
  PREFIX Vsolve_unit
  VERILATOR_ARGS --assert -DSOLVE_TRACE -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
