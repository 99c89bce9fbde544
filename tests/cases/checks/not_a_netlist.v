// A file cut short before its first module
