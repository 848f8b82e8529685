12894beccb3ed702620fbc6bf18a2e42e05dbaf88240696ddf4cbbc03364827e  build/s6_fast/flow/final.def
