dd84edf3f6cc7c46387684a919638b94ec6b5fe135538dc834cc17cbb3665072  build/flow/final.def
