# expect: file
# The sign-off run folder lacks its fast-corner extraction.
set files [lmap file $files {string map {FF.spef FF_absent.spef} $file}]
