# ECO configuration whose except list lacks one removed gate

# Drop _50243_ from the generated names
s/"_50243_", //
