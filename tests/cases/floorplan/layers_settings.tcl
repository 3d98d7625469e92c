# signals allowed up to TopMetal1
set signal_layers Metal2-TopMetal1
