# Core outline, provisional until RTL freeze: release 2.0's side
CORE_SIDE ?= 2430
