# ============================================================================
# CMakeLists.txt
# Verilator build of the cov_proj testbench
# ============================================================================
cmake_minimum_required(VERSION 3.16...3.31)
project(cov_proj_tb CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_package(verilator REQUIRED HINTS $ENV{VERILATOR_ROOT})

# Model stages N4 and N5 serve as the reference
set(MODEL_DIR ${CMAKE_CURRENT_SOURCE_DIR}/../../../model)
add_library(model_stages STATIC ${MODEL_DIR}/src/stages.cpp)
target_include_directories(model_stages PUBLIC ${MODEL_DIR}/include)

# COV_SOURCES is the RTL list, semicolon-separated, from mk/cov.mk
add_executable(cov_proj_tb cov_proj_tb.cpp)
target_compile_options(cov_proj_tb PRIVATE -Wall -Wextra)
target_link_libraries(cov_proj_tb PRIVATE model_stages)
verilate(cov_proj_tb
  SOURCES ${COV_SOURCES}
  TOP_MODULE cov_proj
  PREFIX Vcov_proj
  VERILATOR_ARGS --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
