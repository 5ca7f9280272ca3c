set ::sdc_mode shift
source [file join [file dirname [info script]] sfn_echo.sdc]
