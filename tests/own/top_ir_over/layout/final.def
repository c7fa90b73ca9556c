../../top_ir/layout/final.def