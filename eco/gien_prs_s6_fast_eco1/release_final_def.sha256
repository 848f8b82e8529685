d729af4c4025a2c67e55a6fab57a8ef0ba6ad51075ae3e0a790c27fa34f6f718  build/s6_fast/flow/final.def
