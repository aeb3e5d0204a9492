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
