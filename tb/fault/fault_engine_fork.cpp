// ---------------------------------------------------------------------------
// fault_engine_fork.cpp : checkpoints of the engine run by fork
// ---------------------------------------------------------------------------
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <dirent.h>
#include <fcntl.h>
#include <string>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>
#include <vector>

namespace {

int running = 0;

void reap(bool block)
{
    while (running > 0) {
        int status;
        pid_t pid = waitpid(-1, &status, block ? 0 : WNOHANG);
        if (pid <= 0)
            return;
        running--;
        block = false;
    }
}

void fail(const char* what, const std::string& path)
{
    std::fprintf(stderr, "fault_engine_fork: %s %s: %s\n", what, path.c_str(), std::strerror(errno));
    std::_Exit(3);
}

struct Open {
    int         descriptor;
    std::string path;
    off_t       offset;
    bool        reading;
};

// Files of the case that the run holds open, with their offsets taken
// before the fork. Parent and child share an open file's offset, so a file
// being read (the take table during its load) must get its own.
std::vector<Open> open_files(const std::string& case_dir)
{
    std::vector<Open> found;
    std::string prefix = case_dir + "/";
    DIR* listing = opendir("/proc/self/fd");
    if (!listing)
        fail("cannot list", "/proc/self/fd");
    int own = dirfd(listing);
    struct dirent* entry;
    while ((entry = readdir(listing)) != nullptr) {
        int descriptor = std::atoi(entry->d_name);
        if (entry->d_name[0] == '.' || descriptor == own || descriptor <= 2)
            continue;
        char target[4096];
        std::string link = std::string("/proc/self/fd/") + entry->d_name;
        ssize_t length = readlink(link.c_str(), target, sizeof target - 1);
        if (length <= 0)
            continue;
        target[length] = '\0';
        std::string path(target);
        if (path.compare(0, prefix.size(), prefix) != 0)
            continue;
        int mode = fcntl(descriptor, F_GETFL);
        found.push_back({descriptor, path, lseek(descriptor, 0, SEEK_CUR), (mode & O_ACCMODE) == O_RDONLY});
    }
    closedir(listing);
    return found;
}

void replace(int descriptor, int opened, const std::string& path)
{
    if (dup2(opened, descriptor) < 0)
        fail("cannot redirect", path);
    close(opened);
}

// An output is copied up to the offset and the child appends to its own
// copy. An input is opened again at the same offset.
void redirect(const std::vector<Open>& files, const std::string& case_dir, const std::string& child_dir)
{
    if (mkdir(child_dir.c_str(), 0755) != 0 && errno != EEXIST)
        fail("cannot make", child_dir);
    for (const Open& file : files) {
        if (file.reading) {
            int opened = open(file.path.c_str(), O_RDONLY);
            if (opened < 0 || lseek(opened, file.offset, SEEK_SET) != file.offset)
                fail("cannot reopen", file.path);
            replace(file.descriptor, opened, file.path);
            continue;
        }
        std::string copy = child_dir + file.path.substr(case_dir.size());
        int source = open(file.path.c_str(), O_RDONLY);
        int target = open(copy.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
        if (source < 0 || target < 0)
            fail("cannot copy", file.path);
        char buffer[65536];
        off_t left = file.offset;
        while (left > 0) {
            ssize_t count = read(source, buffer, left < (off_t)sizeof buffer ? left : sizeof buffer);
            if (count <= 0 || write(target, buffer, count) != count)
                fail("cannot copy", file.path);
            left -= count;
        }
        close(source);
        replace(file.descriptor, target, copy);
    }

    // Simulator messages
    int log = open((child_dir + "/sim.log").c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    if (log < 0)
        fail("cannot write", child_dir + "/sim.log");
    dup2(log, 1);
    dup2(log, 2);
    close(log);
}

}  // namespace

// Returns 0 in the clean run and 1 in the copy that takes the upset. At
// most limit copies run at once, and the clean run waits for a free one.
extern "C" int fault_fork(const char* case_dir, const char* child_dir, int limit)
{
    std::fflush(nullptr);
    reap(false);
    while (running >= limit)
        reap(true);
    std::vector<Open> files = open_files(case_dir);
    pid_t pid = fork();
    if (pid < 0) {
        std::perror("fault_engine_fork: fork");
        std::_Exit(3);
    }
    if (pid > 0) {
        running++;
        return 0;
    }
    running = 0;
    redirect(files, case_dir, child_dir);
    return 1;
}

extern "C" void fault_wait_all()
{
    std::fflush(nullptr);
    reap(true);
    while (running > 0)
        reap(true);
}
