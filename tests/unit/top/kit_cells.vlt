`verilator_config

lint_off -rule SPECIFYIGN -file "*/icg_model.v"
