// eldfell_pce clocks and register map

#pragma once

#include <cstdint>

namespace pce {

// Clocks, in ps
// core_clk runs at 889 ps, not 888.9, so that the apb_clk edges slide 5 ps against it every
// four apb_clk periods and visit every phase of core_clk within about 8,000 core cycles.
constexpr uint64_t CORE_HIGH = 444;
constexpr uint64_t CORE_LOW = 445;
constexpr uint64_t APB_HALF = 5000;

// Minimum reset length, and idle core_clk edges after a release
constexpr uint64_t MINIMUM_RESET = 40000;
constexpr uint64_t EDGES_AFTER_RESET = 4;

// Register map
constexpr uint32_t ID = 0x000;
constexpr uint32_t CTRL = 0x004;
constexpr uint32_t STATUS = 0x008;
constexpr uint32_t COMMIT_INDEX = 0x00c;
constexpr uint32_t DELAY_X = 0x010;
constexpr uint32_t DELAY_Y = 0x014;
constexpr uint32_t PHASE_INC = 0x018;
constexpr uint32_t PHASE_WALK = 0x01c;
constexpr uint32_t DRIFT_STEP = 0x020;
constexpr uint32_t DRIFT_SEED = 0x024;
constexpr uint32_t PHASE_SEED = 0x028;
constexpr uint32_t TAP0 = 0x040;
constexpr int FD_TAPS = 4;

}  // namespace pce
