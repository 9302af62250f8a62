// ---------------------------------------------------------------------------
// wall_clock.cpp : wall-clock seconds for the run log
// ---------------------------------------------------------------------------
#include <chrono>

extern "C" double wall_seconds()
{
    using clock = std::chrono::steady_clock;
    return std::chrono::duration<double>(clock::now().time_since_epoch()).count();
}
