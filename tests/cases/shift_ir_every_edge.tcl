# A shift run in which every pin toggles twice in every 10 ns tester cycle, about thirty times what
# shifting draws.
set_power_activity -pins [get_pins *] -density 0.2 -duty 0.5
