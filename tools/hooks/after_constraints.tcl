# Aim repairs and reports at sign-off
set_signoff_aim
