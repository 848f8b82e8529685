eede7bd0a01ea83b72fa1921f66f0ab49fa17efce522e8ebd4abac09082117bb  build/flow/final.def
