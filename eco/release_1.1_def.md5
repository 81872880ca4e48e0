a1b6f2398fad2e3880538bb957c65990  build/pnr/final.def
