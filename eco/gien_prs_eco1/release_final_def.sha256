b6d7cafbb281f743ea233e0be8a7d6f12b62a0d5aea6fd30e1cafd3249015d54  build/flow/final.def
